// Fabric transmitter. An 18-cycle cell time starts when init_done rises. In cycle 0
// we request the head of the first non-empty class from the start class, and a
// grant in cycles 10 to 13 dequeues that class, reads the slot's seven words from
// the cell store and sends 14 words from g + 4. Once the last read is out the slot
// moves to a return register, which frees it or recycles the next multicast copy.
module ipp_fabric_tx (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        fab_grant,
    output wire        fab_req,
    output wire [5:0]  fab_req_tag,
    output wire [31:0] fab_slice,
    output wire [3:0]  fab_soc,

    input  wire [3:0]  head_valid,
    input  wire [31:0] head_slot,
    input  wire [23:0] head_tag,
    output wire        deq_valid,
    output wire [1:0]  deq_class,

    output wire        rd_valid,
    output wire [7:0]  rd_slot,
    output wire [2:0]  rd_word,
    input  wire [63:0] rd_data,

    output wire        rel_valid,
    output wire [7:0]  rel_slot,
    input  wire        rel_ready,
    output wire        rec_valid,
    output wire [7:0]  rec_slot,
    output wire [8:0]  rec_copy,
    input  wire        rec_space,
    output wire        mc_release,
    output wire        mc_release_gen,

    input  wire        init_done,
    input  wire        hold,
    output wire        idle,

    output wire        ev_tx_cell,
    output wire        ev_req_lapsed,
    output wire        ev_grant_ignored
);

    // cell time
    reg  [4:0]  cycle_q;
    reg         last_cycle_q;
    reg         grant_window_q;
    reg         lapse_cycle_q;

    // request
    reg         fab_req_q;
    reg  [5:0]  fab_req_tag_q;
    reg         pending_q;
    reg  [1:0]  req_class_q;
    reg  [7:0]  req_slot_q;
    reg  [5:0]  req_tag_q;
    reg  [1:0]  start_class_q;
    reg         grant_q;
    reg         accept_q;

    // cell being read and sent
    reg         sending_q;
    reg  [4:0]  step_q;
    reg         finish_q;
    reg         finish_own_q;
    reg         cell_done_q;
    reg         cell_full_q;
    reg  [7:0]  cell_slot_q;
    reg  [5:0]  cell_tag_q;
    reg         cell_multicast_q;
    reg  [8:0]  cell_copy_q;
    reg         cell_last_q;
    reg         cell_gen_q;
    reg  [31:0] fab_slice_q;
    reg  [3:0]  fab_soc_q;
    reg  [31:0] second_half_q;

    // return register
    reg         ret_full_q;
    reg         ret_armed_q;
    reg  [7:0]  ret_slot_q;
    reg         ret_multicast_q;
    reg  [8:0]  ret_copy_q;
    reg         ret_last_q;
    reg         ret_gen_q;

    // events
    reg         ev_tx_cell_q;
    reg         ev_req_lapsed_q;
    reg         ev_grant_ignored_q;

    wire        accept;
    wire        lapse;
    wire [5:0]  doubled;
    wire [2:0]  rotated;
    wire [1:0]  offset;
    wire        any_head;
    wire [1:0]  pick_class;
    wire        request;
    wire        read_step;
    wire        word_step;
    wire        half_step;
    wire        move;
    wire        move_armed;
    wire        ret_go;
    wire        ret_free_slot;
    wire        ret_recycle;
    wire [31:0] internal_header;

    // Grant registers at the port. accept_q is the grant already checked
    // against the window and the outstanding request, so the dequeue and the
    // read of word 0 leave from a register.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_q <= 1'b0;
            accept_q <= 1'b0;
        end else begin
            grant_q <= fab_grant;
            accept_q <= fab_grant & grant_window_q & pending_q & ~accept_q & init_done;
        end
    end

    // cell time, cycle 0 in the first cycle with init_done
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_q <= 5'd0;
            last_cycle_q <= 1'b0;
            grant_window_q <= 1'b0;
            lapse_cycle_q <= 1'b0;
        end else if (!init_done) begin
            cycle_q <= 5'd0;
            last_cycle_q <= 1'b0;
            grant_window_q <= 1'b0;
            lapse_cycle_q <= 1'b0;
        end else begin
            cycle_q <= last_cycle_q ? 5'd0 : cycle_q + 5'd1;
            last_cycle_q <= cycle_q == 5'd16;
            grant_window_q <= cycle_q >= 5'd9 && cycle_q <= 5'd12;
            lapse_cycle_q <= cycle_q == 5'd13;
        end
    end

    // class rule: first head at or above the start class, wrapping
    assign doubled = {head_valid[1:0], head_valid};
    assign rotated = doubled[{1'b0, start_class_q} +: 3];
    assign any_head = |head_valid;
    assign offset = rotated[0] ? 2'd0 :
                    rotated[1] ? 2'd1 :
                    rotated[2] ? 2'd2 :
                    2'd3;
    assign pick_class = start_class_q + offset;

    // no request while a return waits, the buffer is full or a memory test is pending
    assign request = init_done & last_cycle_q & any_head & ~hold & rec_space & ~ret_full_q;

    // accept is high in cycles 11 to 14, one cycle after the grant
    assign accept = accept_q;
    assign lapse = pending_q & lapse_cycle_q & ~accept;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fab_req_q <= 1'b0;
            fab_req_tag_q <= 6'd0;
            pending_q <= 1'b0;
            start_class_q <= 2'd0;
        end else if (!init_done) begin
            fab_req_q <= 1'b0;
            fab_req_tag_q <= 6'd0;
            pending_q <= 1'b0;
            start_class_q <= 2'd0;
        end else begin
            fab_req_q <= request;
            fab_req_tag_q <= request ? head_tag[6*pick_class +: 6] : 6'd0;
            if (request)
                pending_q <= 1'b1;
            else if (accept | lapse)
                pending_q <= 1'b0;
            if (accept)
                start_class_q <= 2'd0;
            else if (lapse)
                start_class_q <= req_class_q + 2'd1;
        end
    end

    wire request_clk;

    ipp_clock_gate u_request_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(request),
        .test_enable(scan_en),
        .gated_clk(request_clk)
    );

    always @(posedge request_clk) begin
        req_class_q <= pick_class;
        req_slot_q <= head_slot[8*pick_class +: 8];
        req_tag_q <= head_tag[6*pick_class +: 6];
    end

    // dequeue and the read of word 0 go straight from the registered grant
    assign deq_valid = accept;
    assign deq_class = req_class_q;

    // step_q counts cycles after the grant is taken: reads on even steps 2 to 12,
    // read data on even steps 2 to 14, last word loaded in step 15. The next grant
    // can be taken in step 15, so the end of a cell is kept in finish_q instead.
    assign read_step = sending_q & ~step_q[0] & step_q <= 5'd12;
    assign word_step = sending_q & ~step_q[0] & step_q <= 5'd14;
    assign half_step = sending_q & step_q[0] & step_q >= 5'd3 & step_q <= 5'd15;

    assign rd_valid = accept | read_step;
    assign rd_slot = accept ? req_slot_q : cell_slot_q;
    assign rd_word = accept ? 3'd0 : step_q[3:1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sending_q <= 1'b0;
            step_q <= 5'd0;
            finish_q <= 1'b0;
            finish_own_q <= 1'b0;
            cell_done_q <= 1'b0;
        end else begin
            if (accept) begin
                sending_q <= 1'b1;
                step_q <= 5'd1;
            end else if (sending_q) begin
                sending_q <= step_q != 5'd15;
                step_q <= step_q + 5'd1;
            end
            finish_q <= sending_q & step_q == 5'd15;
            finish_own_q <= sending_q & step_q == 5'd15 & ~accept;
            if (accept)
                cell_done_q <= 1'b0;
            else if (finish_own_q)
                cell_done_q <= 1'b1;
        end
    end

    // cell registers
    wire cell_clk;
    wire meta_clk;
    wire meta_load;

    ipp_clock_gate u_cell_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(accept),
        .test_enable(scan_en),
        .gated_clk(cell_clk)
    );

    always @(posedge cell_clk) begin
        cell_slot_q <= req_slot_q;
        cell_tag_q <= req_tag_q;
    end

    assign meta_load = sending_q & step_q == 5'd2;

    ipp_clock_gate u_meta_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(meta_load),
        .test_enable(scan_en),
        .gated_clk(meta_clk)
    );

    always @(posedge meta_clk) begin
        cell_multicast_q <= rd_data[25];
        cell_copy_q <= rd_data[24:16];
        cell_last_q <= rd_data[15];
        cell_gen_q <= rd_data[14];
    end

    // the cell leaves the cell registers once its last read is out and the return register is free
    assign move = cell_full_q & ~ret_full_q & (~sending_q | step_q >= 5'd14);
    // finish_own_q leaves out a cell that was followed by a grant in its step 15
    assign move_armed = cell_done_q | finish_own_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cell_full_q <= 1'b0;
        else if (accept)
            cell_full_q <= 1'b1;
        else if (move)
            cell_full_q <= 1'b0;
    end

    // slices: word 0 builds the internal header, then each store word gives two slice words
    assign internal_header = {cell_tag_q, rd_data[25], cell_tag_q[5:4], 23'd0};

    wire slice_clk;
    wire slice_load;

    assign slice_load = word_step | half_step;

    ipp_clock_gate u_slice_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(slice_load),
        .test_enable(scan_en),
        .gated_clk(slice_clk)
    );

    always @(posedge slice_clk) begin
        if (word_step) begin
            second_half_q <= step_q == 5'd2 ? rd_data[63:32] : rd_data[31:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fab_slice_q <= 32'd0;
            fab_soc_q <= 4'd0;
        end else begin
            if (word_step)
                fab_slice_q <= step_q == 5'd2 ? internal_header : rd_data[63:32];
            else if (half_step)
                fab_slice_q <= second_half_q;
            else if (finish_q)
                fab_slice_q <= 32'd0;
            fab_soc_q <= {4{sending_q & step_q == 5'd2}};
        end
    end

    // return register
    wire ret_clk;

    ipp_clock_gate u_ret_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(move),
        .test_enable(scan_en),
        .gated_clk(ret_clk)
    );

    always @(posedge ret_clk) begin
        ret_slot_q <= cell_slot_q;
        ret_multicast_q <= cell_multicast_q;
        ret_copy_q <= cell_copy_q;
        ret_last_q <= cell_last_q;
        ret_gen_q <= cell_gen_q;
    end

    assign ret_free_slot = ret_full_q & ret_armed_q & (~ret_multicast_q | ret_last_q);
    assign ret_recycle = ret_full_q & ret_armed_q & ret_multicast_q & ~ret_last_q;
    assign ret_go = (ret_free_slot & rel_ready) | (ret_recycle & rec_space);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ret_full_q <= 1'b0;
            ret_armed_q <= 1'b0;
        end else if (move) begin
            ret_full_q <= 1'b1;
            ret_armed_q <= move_armed;
        end else if (ret_go) begin
            ret_full_q <= 1'b0;
            ret_armed_q <= 1'b0;
        end else if (finish_q) begin
            ret_armed_q <= ret_full_q;
        end
    end

    assign rel_valid = ret_free_slot;
    assign rel_slot = ret_slot_q;
    assign rec_valid = ret_recycle & rec_space;
    assign rec_slot = ret_slot_q;
    assign rec_copy = ret_copy_q;
    assign mc_release = ret_free_slot & rel_ready & ret_multicast_q;
    assign mc_release_gen = ret_gen_q;

    // events
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_tx_cell_q <= 1'b0;
            ev_req_lapsed_q <= 1'b0;
            ev_grant_ignored_q <= 1'b0;
        end else begin
            ev_tx_cell_q <= sending_q & step_q == 5'd2;
            ev_req_lapsed_q <= lapse;
            ev_grant_ignored_q <= grant_q & ~accept;
        end
    end

    assign fab_req = fab_req_q;
    assign fab_req_tag = fab_req_tag_q;
    assign fab_slice = fab_slice_q;
    assign fab_soc = fab_soc_q;
    assign ev_tx_cell = ev_tx_cell_q;
    assign ev_req_lapsed = ev_req_lapsed_q;
    assign ev_grant_ignored = ev_grant_ignored_q;
    assign idle = ~pending_q & ~fab_req_q & ~cell_full_q & ~ret_full_q;

    // The request rule keeps the cell registers free for every grant. The check is
    // off during reset, where registers can still hold their start values, and its
    // empty reset branch keeps rst_n an asynchronous reset for lint and synthesis.
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
        end else if (accept) begin
            assert (!cell_full_q);
        end

endmodule
