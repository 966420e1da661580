// Catfish-IPP: OC-48 ATM input port processor
module ipp #(
    parameter RECYCLE_DEPTH = 64
) (
    // clocks and resets
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        line_clk,
    input  wire        line_rst_n,
    input  wire        aclk,
    input  wire        aresetn,

    // line lanes, west edge
    input  wire [31:0] lane_data,
    input  wire [3:0]  lane_valid,
    input  wire [3:0]  lane_mark,

    // fabric, east edge
    output wire [31:0] fab_slice,
    output wire [3:0]  fab_soc,
    output wire        fab_req,
    output wire [5:0]  fab_req_tag,
    input  wire        fab_grant,

    // AXI4-Lite, south edge
    input  wire        axi_awvalid,
    output wire        axi_awready,
    input  wire [15:0] axi_awaddr,
    input  wire        axi_wvalid,
    output wire        axi_wready,
    input  wire [31:0] axi_wdata,
    input  wire [3:0]  axi_wstrb,
    output wire        axi_bvalid,
    input  wire        axi_bready,
    output wire [1:0]  axi_bresp,
    input  wire        axi_arvalid,
    output wire        axi_arready,
    input  wire [15:0] axi_araddr,
    output wire        axi_rvalid,
    input  wire        axi_rready,
    output wire [31:0] axi_rdata,
    output wire [1:0]  axi_rresp,
    output wire        irq,

    // test, south edge
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [3:0]  scan_clk,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,
    input  wire        mbist_start,
    output wire        mbist_done,
    output wire        mbist_fail
);

    // released resets
    wire        core_rst_sync_n;
    wire        line_rst_sync_n;
    wire        axi_rst_sync_n;
    wire        fifo_rd_rst_n;
    wire        lookup_rst_n;
    wire        cell_store_rst_n;
    wire        queue_rst_n;
    wire        multicast_rst_n;
    wire        fabric_tx_rst_n;
    wire        registers_rst_n;
    wire        mbist_rst_n;

    // line side
    wire        lane_word_valid;
    wire [31:0] lane_word_data;
    wire        lanes_aligned;
    wire        lane_align_error;
    wire        cell_valid;
    wire [31:0] cell_data;
    wire        cell_start;
    wire        cell_end;
    wire [1:0]  delineation_state;
    wire        ev_cell;
    wire        ev_hec_corrected;
    wire        ev_hec_discard;
    wire        ev_idle;
    wire        ev_sync_loss;

    // ingress FIFO, core side
    wire        fifo_valid;
    wire [31:0] fifo_data;
    wire        fifo_start;
    wire        fifo_end;
    wire        fifo_ready;
    wire        fifo_flush;
    wire [6:0]  line_events;
    wire [2:0]  line_status;

    // free list and slot return
    wire        free_valid;
    wire [7:0]  free_slot;
    wire        free_take;
    wire        rel_valid;
    wire [7:0]  rel_slot;
    wire        rel_ready;

    // payload writes
    wire        cs_wr_valid;
    wire [7:0]  cs_wr_slot;
    wire [2:0]  cs_wr_word;
    wire [63:0] cs_wr_data;
    wire        cs_wr_ready;

    // word-0 writes
    wire        hd_valid;
    wire [7:0]  hd_slot;
    wire [63:0] hd_data;
    wire [63:0] hd_mask;
    wire        hd_ready;

    // transmit reads
    wire        rd_valid;
    wire [7:0]  rd_slot;
    wire [2:0]  rd_word;
    wire [63:0] rd_data;

    // arrivals and enqueue
    wire        arr_valid;
    wire [7:0]  arr_slot;
    wire [34:0] arr_entry;
    wire [3:0]  arr_ptclp;
    wire        arr_gen;
    wire        arr_ready;
    wire        enq_valid;
    wire [7:0]  enq_slot;
    wire [5:0]  enq_tag;
    wire        enq_ready;

    // class heads and dequeue
    wire [3:0]  head_valid;
    wire [31:0] head_slot;
    wire [23:0] head_tag;
    wire        deq_valid;
    wire [1:0]  deq_class;

    // recycling
    wire        rec_valid;
    wire [7:0]  rec_slot;
    wire [8:0]  rec_copy;
    wire        rec_space;
    wire        mc_release;
    wire        mc_release_gen;
    wire        mc_lookup;
    wire        mc_abandon;
    wire        mc_cell_gen;
    wire [8:0]  mc_count0;
    wire [8:0]  mc_count1;

    // table commands
    wire        tbl_req;
    wire        tbl_write;
    wire [2:0]  tbl_sel;
    wire [8:0]  tbl_index;
    wire [63:0] tbl_wdata;
    wire        lookup_tbl_done;
    wire [63:0] lookup_tbl_rdata;
    wire        copy_tbl_done;
    wire [63:0] copy_tbl_rdata;

    // control and status
    wire        mc_gen;
    wire        mbist_request;
    wire        lookup_init_done;
    wire        queue_init_done;
    wire        init_done;
    wire        mbist_busy;
    wire        ev_miss;
    wire        ev_no_slot;
    wire        ev_tx_cell;
    wire        ev_req_lapsed;
    wire        ev_grant_ignored;

    // memory test
    wire        hold;
    wire        restart;
    wire        lookup_idle;
    wire        multicast_idle;
    wire        queue_idle;
    wire        tx_idle;
    wire        bist_en;
    wire        bist_men;
    wire        bist_wen;
    wire        bist_ren;
    wire [8:0]  bist_addr;
    wire        bist_data;
    wire        bist_compare;
    wire        bist_expect;
    wire [9:0]  bist_error;

    assign init_done = lookup_init_done & queue_init_done;

    // chains are stitched after placement
    assign scan_out = 8'b0;

    ipp_clock_reset u_clock_reset (
        .core_clk(core_clk),
        .line_clk(line_clk),
        .aclk(aclk),
        .core_rst_n(core_rst_n),
        .line_rst_n(line_rst_n),
        .aresetn(aresetn),
        .test_mode(test_mode),
        .core_rst_sync_n(core_rst_sync_n),
        .line_rst_sync_n(line_rst_sync_n),
        .axi_rst_sync_n(axi_rst_sync_n)
    );

    ipp_lane_rx u_lane_rx (
        .clk(line_clk),
        .rst_n(line_rst_sync_n),
        .scan_en(scan_en),
        .lane_data(lane_data),
        .lane_valid(lane_valid),
        .lane_mark(lane_mark),
        .word_valid(lane_word_valid),
        .word_data(lane_word_data),
        .aligned(lanes_aligned),
        .align_error(lane_align_error)
    );

    ipp_cell_delineate u_delineate (
        .clk(line_clk),
        .rst_n(line_rst_sync_n),
        .scan_en(scan_en),
        .word_valid(lane_word_valid),
        .word_data(lane_word_data),
        .cell_valid(cell_valid),
        .cell_data(cell_data),
        .cell_start(cell_start),
        .cell_end(cell_end),
        .state(delineation_state),
        .ev_cell(ev_cell),
        .ev_hec_corrected(ev_hec_corrected),
        .ev_hec_discard(ev_hec_discard),
        .ev_idle(ev_idle),
        .ev_sync_loss(ev_sync_loss)
    );

    // Every core unit takes the core reset from a flop of its own, so that no
    // reset net has to cross the die.
    ipp_reset_stage u_ingress_fifo_reset (
        .clk(core_clk),
        .rst_n(core_rst_sync_n),
        .test_mode(test_mode),
        .unit_rst_n(fifo_rd_rst_n)
    );

    ipp_ingress_fifo u_ingress_fifo (
        .wr_clk(line_clk),
        .wr_rst_n(line_rst_sync_n),
        .rd_clk(core_clk),
        .rd_rst_n(fifo_rd_rst_n),
        .scan_en(scan_en),
        .wr_valid(cell_valid),
        .wr_data(cell_data),
        .wr_start(cell_start),
        .wr_end(cell_end),
        .wr_events({lane_align_error, ev_sync_loss, ev_idle, ev_hec_discard, ev_hec_corrected, ev_cell}),
        .wr_status({delineation_state, lanes_aligned}),
        .rd_valid(fifo_valid),
        .rd_data(fifo_data),
        .rd_start(fifo_start),
        .rd_end(fifo_end),
        .rd_ready(fifo_ready),
        .rd_flush(fifo_flush),
        .rd_events(line_events),
        .rd_status(line_status)
    );

    ipp_reset_stage u_lookup_reset (
        .clk(core_clk),
        .rst_n(core_rst_sync_n),
        .test_mode(test_mode),
        .unit_rst_n(lookup_rst_n)
    );

    ipp_lookup u_lookup (
        .clk(core_clk),
        .rst_n(lookup_rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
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
        .tbl_done(lookup_tbl_done),
        .tbl_rdata(lookup_tbl_rdata),
        .init_done(lookup_init_done),
        .hold(hold),
        .idle(lookup_idle),
        .restart(restart),
        .ev_miss(ev_miss),
        .ev_no_slot(ev_no_slot),
        .bist_en(bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_compare(bist_compare),
        .bist_expect(bist_expect),
        .bist_error(bist_error[3:0])
    );

    ipp_reset_stage u_cell_store_reset (
        .clk(core_clk),
        .rst_n(core_rst_sync_n),
        .test_mode(test_mode),
        .unit_rst_n(cell_store_rst_n)
    );

    ipp_cell_store u_cell_store (
        .clk(core_clk),
        .rst_n(cell_store_rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .in_valid(cs_wr_valid),
        .in_slot(cs_wr_slot),
        .in_word(cs_wr_word),
        .in_data(cs_wr_data),
        .in_ready(cs_wr_ready),
        .hd_valid(hd_valid),
        .hd_slot(hd_slot),
        .hd_data(hd_data),
        .hd_mask(hd_mask),
        .hd_ready(hd_ready),
        .rd_valid(rd_valid),
        .rd_slot(rd_slot),
        .rd_word(rd_word),
        .rd_data(rd_data),
        .bist_en(bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_compare(bist_compare),
        .bist_expect(bist_expect),
        .bist_error(bist_error[7:4])
    );

    ipp_reset_stage u_queue_manager_reset (
        .clk(core_clk),
        .rst_n(core_rst_sync_n),
        .test_mode(test_mode),
        .unit_rst_n(queue_rst_n)
    );

    ipp_queue_manager u_queue_manager (
        .clk(core_clk),
        .rst_n(queue_rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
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
        .init_done(queue_init_done),
        .hold(hold),
        .idle(queue_idle),
        .restart(restart),
        .bist_en(bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_compare(bist_compare),
        .bist_expect(bist_expect),
        .bist_error(bist_error[9])
    );

    ipp_reset_stage u_multicast_reset (
        .clk(core_clk),
        .rst_n(core_rst_sync_n),
        .test_mode(test_mode),
        .unit_rst_n(multicast_rst_n)
    );

    ipp_multicast #(
        .RECYCLE_DEPTH(RECYCLE_DEPTH)
    ) u_multicast (
        .clk(core_clk),
        .rst_n(multicast_rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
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
        .tbl_done(copy_tbl_done),
        .tbl_rdata(copy_tbl_rdata),
        .mc_count0(mc_count0),
        .mc_count1(mc_count1),
        .hold(hold),
        .idle(multicast_idle),
        .restart(restart),
        .bist_en(bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_compare(bist_compare),
        .bist_expect(bist_expect),
        .bist_error(bist_error[8])
    );

    ipp_reset_stage u_fabric_tx_reset (
        .clk(core_clk),
        .rst_n(core_rst_sync_n),
        .test_mode(test_mode),
        .unit_rst_n(fabric_tx_rst_n)
    );

    ipp_fabric_tx u_fabric_tx (
        .clk(core_clk),
        .rst_n(fabric_tx_rst_n),
        .scan_en(scan_en),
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
        .idle(tx_idle),
        .ev_tx_cell(ev_tx_cell),
        .ev_req_lapsed(ev_req_lapsed),
        .ev_grant_ignored(ev_grant_ignored)
    );

    ipp_reset_stage u_axi_regs_reset (
        .clk(core_clk),
        .rst_n(core_rst_sync_n),
        .test_mode(test_mode),
        .unit_rst_n(registers_rst_n)
    );

    ipp_axi_regs u_axi_regs (
        .aclk(aclk),
        .axi_rst_n(axi_rst_sync_n),
        .clk(core_clk),
        .rst_n(registers_rst_n),
        .scan_en(scan_en),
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
        .tbl_done(lookup_tbl_done | copy_tbl_done),
        .tbl_rdata(lookup_tbl_rdata | copy_tbl_rdata),
        .mc_gen(mc_gen),
        .mbist_request(mbist_request),
        .init_done(init_done),
        .line_status(line_status),
        .mbist_busy(mbist_busy),
        .mbist_done(mbist_done),
        .mbist_fail(mbist_fail),
        .mc_count0(mc_count0),
        .mc_count1(mc_count1),
        .events({ev_grant_ignored, ev_req_lapsed, ev_tx_cell, ev_no_slot, ev_miss, line_events})
    );

    ipp_reset_stage u_mbist_reset (
        .clk(core_clk),
        .rst_n(core_rst_sync_n),
        .test_mode(test_mode),
        .unit_rst_n(mbist_rst_n)
    );

    ipp_mbist u_mbist (
        .clk(core_clk),
        .rst_n(mbist_rst_n),
        .scan_en(scan_en),
        .mbist_request(mbist_request),
        .mbist_start(mbist_start),
        .hold(hold),
        .idle(lookup_idle & multicast_idle & queue_idle & tx_idle),
        .restart(restart),
        .bist_en(bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_compare(bist_compare),
        .bist_expect(bist_expect),
        .bist_error(bist_error),
        .busy(mbist_busy),
        .done(mbist_done),
        .fail(mbist_fail)
    );

endmodule
