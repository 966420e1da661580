// Enqueue port, copy lists and recycling buffer. Each job takes a recycled copy,
// or a new arrival when the buffer is empty, reads the copy-list entry if it is
// multicast, writes word 0 of the slot and then links the slot into its class.
// The first copy writes word 0 whole, and a recycled copy keeps PT/CLP and the
// generation through the write mask. The multicast counts rise at the lookup's
// result and fall when the lookup abandons the cell or its last copy is sent.
module ipp_multicast #(
    parameter RECYCLE_DEPTH = 32
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,

    // arrivals from the lookup
    input  wire        arr_valid,
    input  wire [7:0]  arr_slot,
    input  wire [34:0] arr_entry,
    input  wire [3:0]  arr_ptclp,
    input  wire        arr_gen,
    output wire        arr_ready,
    input  wire        mc_lookup,
    input  wire        mc_abandon,
    input  wire        mc_cell_gen,

    // recycling and release from the transmitter
    input  wire        rec_valid,
    input  wire [7:0]  rec_slot,
    input  wire [8:0]  rec_copy,
    output wire        rec_space,
    input  wire        mc_release,
    input  wire        mc_release_gen,

    // word-0 writes
    output wire        hd_valid,
    output wire [7:0]  hd_slot,
    output wire [63:0] hd_data,
    output wire [63:0] hd_mask,
    input  wire        hd_ready,

    // queue manager
    output wire        enq_valid,
    output wire [7:0]  enq_slot,
    output wire [5:0]  enq_tag,
    input  wire        enq_ready,

    // table commands
    input  wire        tbl_req,
    input  wire        tbl_write,
    input  wire [2:0]  tbl_sel,
    input  wire [8:0]  tbl_index,
    input  wire [63:0] tbl_wdata,
    output wire        tbl_done,
    output wire [63:0] tbl_rdata,

    // status and quiesce
    output wire [8:0]  mc_count0,
    output wire [8:0]  mc_count1,
    input  wire        hold,
    output wire        idle,
    input  wire        restart,

    // memory test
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

    localparam POINTER_BITS = (RECYCLE_DEPTH <= 16) ? 4 : ((RECYCLE_DEPTH <= 32) ? 5 : 6);
    localparam [31:0] DEPTH_WORD = RECYCLE_DEPTH;
    localparam [31:0] LAST_WORD = RECYCLE_DEPTH - 1;
    localparam [POINTER_BITS-1:0] LAST_ENTRY = LAST_WORD[POINTER_BITS-1:0];
    localparam [POINTER_BITS:0] FULL_COUNT = DEPTH_WORD[POINTER_BITS:0];
    localparam [63:0] KEEP_MASK = ~((64'hf << 32) | (64'h1 << 14));

    // recycling buffer state
    reg  [POINTER_BITS-1:0] write_ptr_q;
    reg  [POINTER_BITS-1:0] read_ptr_q;
    reg  [POINTER_BITS:0]   rec_count_q;
    wire [17*RECYCLE_DEPTH-1:0] rec_entries;
    wire [16:0]             rec_head;

    // job and output state
    reg         job_busy_q;
    reg  [1:0]  job_stage_q;
    reg         job_ready_q;
    reg         hd_pending_q;
    reg         enq_pending_q;
    reg         tbl_busy_q;
    reg  [2:0]  tbl_stage_q;
    reg         tbl_read_done_q;
    reg  [8:0]  count0_q;
    reg  [8:0]  count1_q;

    // copy-list port
    reg         cl_men_q;
    reg         cl_wen_q;
    reg         cl_ren_q;
    reg  [8:0]  cl_addr_q;
    wire [63:0] copy_entry;

    // job registers
    reg  [7:0]  job_slot_q;
    reg         job_copy_q;
    reg         job_recycled_q;
    reg  [3:0]  job_ptclp_q;
    reg         job_gen_q;
    reg  [33:0] job_entry_q;

    // output registers
    reg  [7:0]  out_slot_q;
    reg  [49:0] out_word_q;
    reg  [5:0]  out_tag_q;
    reg         out_recycled_q;

    // job selection, recycled copies first
    wire        rec_empty;
    wire        select_rec;
    wire        select_arr;
    wire        select;
    wire        move;
    wire        hd_done;
    wire        tbl_issue;
    wire        addr_load;

    assign rec_empty = (rec_count_q == {(POINTER_BITS + 1){1'b0}});
    assign select_rec = ~job_busy_q & ~rec_empty;
    assign arr_ready = ~job_busy_q & rec_empty;
    assign select_arr = arr_ready & arr_valid;
    assign select = select_rec | select_arr;

    assign move = job_ready_q & ~hd_pending_q & ~enq_pending_q;
    assign hd_done = hd_pending_q & hd_ready;

    // Table commands wait for a cycle with no job, because a job holds its
    // copy-list read data in the wrapper register until it can move on.
    assign tbl_issue = tbl_req & (tbl_sel == 3'd4) & ~tbl_busy_q & ~job_busy_q & ~select & ~hold;
    assign addr_load = select | tbl_issue;

    // recycling buffer pointers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr_q <= {POINTER_BITS{1'b0}};
            read_ptr_q <= {POINTER_BITS{1'b0}};
            rec_count_q <= {(POINTER_BITS + 1){1'b0}};
        end else if (restart) begin
            write_ptr_q <= {POINTER_BITS{1'b0}};
            read_ptr_q <= {POINTER_BITS{1'b0}};
            rec_count_q <= {(POINTER_BITS + 1){1'b0}};
        end else begin
            if (rec_valid)
                write_ptr_q <= (write_ptr_q == LAST_ENTRY) ? {POINTER_BITS{1'b0}} : write_ptr_q + 1'b1;
            if (select_rec)
                read_ptr_q <= (read_ptr_q == LAST_ENTRY) ? {POINTER_BITS{1'b0}} : read_ptr_q + 1'b1;
            if (rec_valid & ~select_rec)
                rec_count_q <= rec_count_q + 1'b1;
            else if (select_rec & ~rec_valid)
                rec_count_q <= rec_count_q - 1'b1;
        end
    end

    assign rec_space = (rec_count_q != FULL_COUNT);

    // buffer entries {slot, copy index}
    genvar e;
    generate
        for (e = 0; e < RECYCLE_DEPTH; e = e + 1) begin : g_entry
            wire        entry_clk;
            reg  [16:0] entry_q;

            ipp_clock_gate u_gate (
                .clk(clk),
                .rst_n(rst_n),
                .enable(rec_valid & (write_ptr_q == e)),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk)
                entry_q <= {rec_slot, rec_copy};

            assign rec_entries[17*e +: 17] = entry_q;
        end
    endgenerate

    assign rec_head = rec_entries[17*read_ptr_q +: 17];

    // job, output and table sequencing
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_busy_q <= 1'b0;
            job_stage_q <= 2'b00;
            job_ready_q <= 1'b0;
            hd_pending_q <= 1'b0;
            enq_pending_q <= 1'b0;
            tbl_busy_q <= 1'b0;
            tbl_stage_q <= 3'b000;
            tbl_read_done_q <= 1'b0;
            cl_men_q <= 1'b0;
            cl_wen_q <= 1'b0;
            cl_ren_q <= 1'b0;
        end else if (restart) begin
            job_busy_q <= 1'b0;
            job_stage_q <= 2'b00;
            job_ready_q <= 1'b0;
            hd_pending_q <= 1'b0;
            enq_pending_q <= 1'b0;
            tbl_busy_q <= 1'b0;
            tbl_stage_q <= 3'b000;
            tbl_read_done_q <= 1'b0;
            cl_men_q <= 1'b0;
            cl_wen_q <= 1'b0;
            cl_ren_q <= 1'b0;
        end else begin
            if (select)
                job_busy_q <= 1'b1;
            else if (move)
                job_busy_q <= 1'b0;

            job_stage_q <= {job_stage_q[0], select};

            if (job_stage_q[1])
                job_ready_q <= 1'b1;
            else if (move)
                job_ready_q <= 1'b0;

            // word 0 first, then the enqueue, so a queued slot always has its header
            if (move)
                hd_pending_q <= 1'b1;
            else if (hd_ready)
                hd_pending_q <= 1'b0;

            if (hd_done)
                enq_pending_q <= 1'b1;
            else if (enq_ready)
                enq_pending_q <= 1'b0;

            tbl_busy_q <= tbl_issue | (tbl_busy_q & (tbl_req | (|tbl_stage_q)));
            tbl_stage_q <= {tbl_stage_q[1:0], tbl_issue};
            tbl_read_done_q <= tbl_stage_q[1] & ~tbl_write;

            cl_men_q <= (select & (select_rec | arr_entry[0])) | tbl_issue;
            cl_wen_q <= tbl_issue & tbl_write;
            cl_ren_q <= select | (tbl_issue & ~tbl_write);
        end
    end

    // Multicast cell counts. The count events are registered first, because
    // they come from the lookup and from the transmitter on the far side of the
    // die. An abandon and a release can meet in one cycle, so a count can
    // fall by two.
    reg count_up0_q;
    reg count_up1_q;
    reg count_abandon0_q;
    reg count_abandon1_q;
    reg count_down0_q;
    reg count_down1_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_up0_q <= 1'b0;
            count_up1_q <= 1'b0;
            count_abandon0_q <= 1'b0;
            count_abandon1_q <= 1'b0;
            count_down0_q <= 1'b0;
            count_down1_q <= 1'b0;
            count0_q <= 9'd0;
            count1_q <= 9'd0;
        end else if (restart) begin
            count_up0_q <= 1'b0;
            count_up1_q <= 1'b0;
            count_abandon0_q <= 1'b0;
            count_abandon1_q <= 1'b0;
            count_down0_q <= 1'b0;
            count_down1_q <= 1'b0;
            count0_q <= 9'd0;
            count1_q <= 9'd0;
        end else begin
            count_up0_q <= mc_lookup & ~mc_cell_gen;
            count_up1_q <= mc_lookup & mc_cell_gen;
            count_abandon0_q <= mc_abandon & ~mc_cell_gen;
            count_abandon1_q <= mc_abandon & mc_cell_gen;
            count_down0_q <= mc_release & ~mc_release_gen;
            count_down1_q <= mc_release & mc_release_gen;

            count0_q <= count0_q + {8'd0, count_up0_q} - {8'd0, count_abandon0_q} - {8'd0, count_down0_q};
            count1_q <= count1_q + {8'd0, count_up1_q} - {8'd0, count_abandon1_q} - {8'd0, count_down1_q};
        end
    end

    assign mc_count0 = count0_q;
    assign mc_count1 = count1_q;

    // copy-list address
    wire addr_clk;

    ipp_clock_gate u_addr_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(addr_load),
        .test_enable(scan_en),
        .gated_clk(addr_clk)
    );

    always @(posedge addr_clk) begin
        if (select_rec)
            cl_addr_q <= rec_head[8:0];
        else if (select_arr)
            cl_addr_q <= arr_entry[15:7];
        else
            cl_addr_q <= tbl_index;
    end

    // job registers
    wire job_clk;

    ipp_clock_gate u_job_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(select),
        .test_enable(scan_en),
        .gated_clk(job_clk)
    );

    always @(posedge job_clk) begin
        job_slot_q <= select_rec ? rec_head[16:9] : arr_slot;
        job_copy_q <= select_rec | arr_entry[0];
        job_recycled_q <= select_rec;
        job_ptclp_q <= arr_ptclp;
        job_gen_q <= arr_gen;
        job_entry_q <= arr_entry[34:1];
    end

    // word 0 and tag of the copy
    wire [49:0] copy_word;
    wire [49:0] unicast_word;
    wire out_clk;

    assign copy_word = {copy_entry[63:36], job_ptclp_q, copy_entry[35:30], 1'b1, copy_entry[29:21], copy_entry[20], job_gen_q};
    assign unicast_word = {job_entry_q[33:6], job_ptclp_q, job_entry_q[5:0], 12'd0};

    ipp_clock_gate u_out_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(move),
        .test_enable(scan_en),
        .gated_clk(out_clk)
    );

    always @(posedge out_clk) begin
        out_slot_q <= job_slot_q;
        out_word_q <= job_copy_q ? copy_word : unicast_word;
        out_tag_q <= job_copy_q ? copy_entry[35:30] : job_entry_q[5:0];
        out_recycled_q <= job_recycled_q;
    end

    assign hd_valid = hd_pending_q;
    assign hd_slot = out_slot_q;
    assign hd_data = {out_word_q, 14'd0};
    assign hd_mask = out_recycled_q ? KEEP_MASK : {64{1'b1}};
    assign enq_valid = enq_pending_q;
    assign enq_slot = out_slot_q;
    assign enq_tag = out_tag_q;

    // Table command results. The read data select is registered a stage early from
    // the held command, because tbl_write comes from the register file across the die.
    assign tbl_done = tbl_stage_q[2];
    assign tbl_rdata = {64{tbl_read_done_q}} & copy_entry;

    ipp_sram_512x64 u_copy_list (
        .clk(clk),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .men(cl_men_q),
        .wen(cl_wen_q),
        .ren(cl_ren_q),
        .addr(cl_addr_q),
        .wdata(tbl_wdata),
        .wmask({64{1'b1}}),
        .rdata(copy_entry),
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

    assign idle = ~job_busy_q & ~hd_pending_q & ~enq_pending_q & rec_empty & ~tbl_busy_q;

    // The transmitter pushes only while rec_space is high. The check is off during
    // reset, where registers can still hold their start values, and its empty reset
    // branch keeps rst_n an asynchronous reset for lint and synthesis.
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
        end else if (rec_valid) begin
            assert (rec_space);
        end

endmodule
