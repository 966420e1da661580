// Header lookup and payload intake. We read cells word by word from the ingress
// FIFO, take a slot at the header, hash the key to a set and read all four ways,
// while the payload goes to the cell store in pairs of line words. The way
// compare runs in the cycle the wrappers' read registers hold the data, and a hit
// is passed to the enqueue port only once the whole cell has been stored, so a
// cell cut short by a FIFO flush, or by hold while its next word is missing,
// never reaches a queue.
module ipp_lookup (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,

    // ingress FIFO
    input  wire        fifo_valid,
    input  wire [31:0] fifo_data,
    input  wire        fifo_start,
    input  wire        fifo_end,
    input  wire        fifo_flush,
    output wire        fifo_ready,

    // free list
    input  wire        free_valid,
    input  wire [7:0]  free_slot,
    output wire        free_take,

    // payload writes
    output wire        cs_wr_valid,
    output wire [7:0]  cs_wr_slot,
    output wire [2:0]  cs_wr_word,
    output wire [63:0] cs_wr_data,
    input  wire        cs_wr_ready,

    // arrivals
    output wire        arr_valid,
    output wire [7:0]  arr_slot,
    output wire [34:0] arr_entry,
    output wire [3:0]  arr_ptclp,
    output wire        arr_gen,
    input  wire        arr_ready,
    input  wire        mc_gen,

    // multicast counts
    output wire        mc_lookup,
    output wire        mc_abandon,
    output wire        mc_cell_gen,

    // table commands
    input  wire        tbl_req,
    input  wire        tbl_write,
    input  wire [2:0]  tbl_sel,
    input  wire [8:0]  tbl_index,
    input  wire [63:0] tbl_wdata,
    output wire        tbl_done,
    output wire [63:0] tbl_rdata,

    // status and quiesce
    output wire        init_done,
    input  wire        hold,
    output wire        idle,
    input  wire        restart,
    output wire        ev_miss,
    output wire        ev_no_slot,

    // memory test
    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [8:0]  bist_addr,
    input  wire        bist_data,
    input  wire        bist_compare,
    input  wire        bist_expect,
    output wire [3:0]  bist_error
);

    // control state
    reg         clear_q;
    reg         init_done_q;
    reg         cell_q;
    reg         drop_q;
    reg         close_q;
    reg         kept_q;
    reg  [3:0]  word_q;
    reg         pending_valid_q;
    reg  [2:0]  look_q;
    reg         arr_valid_q;
    reg         tbl_busy_q;
    reg  [2:0]  tbl_stage_q;
    reg  [3:0]  tbl_read_way_q;
    reg         ev_miss_q;
    reg         ev_no_slot_q;
    reg         result_q;
    reg         counted_q;
    reg         mc_lookup_q;
    reg         mc_abandon_q;

    // way port
    reg  [3:0]  way_men_q;
    reg         way_wen_q;
    reg         way_ren_q;
    reg  [8:0]  way_addr_q;
    wire [63:0] way_wdata;
    wire [63:0] way0_rdata;
    wire [63:0] way1_rdata;
    wire [63:0] way2_rdata;
    wire [63:0] way3_rdata;

    // cell registers
    reg  [27:0] key_q;
    reg  [3:0]  ptclp_q;
    reg         gen_q;
    reg  [7:0]  slot_q;
    reg  [31:0] stage_q;
    reg  [63:0] pending_data_q;
    reg  [2:0]  pending_word_q;
    reg         hit_q;
    reg  [34:0] entry_q;
    reg  [7:0]  arr_slot_q;
    reg  [34:0] arr_entry_q;
    reg  [3:0]  arr_ptclp_q;
    reg         arr_gen_q;

    // FIFO pops
    wire        start_ok;
    wire        pop;
    wire        header_pop;
    wire        header_go;
    wire        header_drop;
    wire        payload_pop;
    wire        odd_pop;
    wire        even_pop;
    wire        last_pop;
    wire        abandon;
    wire        count_cell;
    wire        write_done;
    wire        close_go;
    wire        clear_last;
    wire        tbl_issue;
    wire        addr_load;

    assign start_ok = ~clear_q & ~hold & ~close_q & ~(|look_q);
    assign fifo_ready = ~fifo_flush & (cell_q ? (word_q[0] | ~pending_valid_q) : (drop_q | start_ok));
    assign pop = fifo_valid & fifo_ready;

    // A word outside a cell without its start flag is popped and discarded.
    assign header_pop = pop & ~cell_q & ~drop_q & fifo_start;
    assign header_go = header_pop & (kept_q | free_valid);
    assign header_drop = header_pop & ~kept_q & ~free_valid;
    assign free_take = header_pop & ~kept_q & free_valid;

    assign payload_pop = pop & cell_q;
    assign odd_pop = payload_pop & word_q[0];
    assign even_pop = payload_pop & ~word_q[0];
    assign last_pop = payload_pop & fifo_end;

    // A cell is abandoned on a flush, and under hold once its next word is
    // missing, because the line can pause without limit and the memory test
    // waits for idle. Its slot is kept and its later words are discarded.
    assign abandon = cell_q & (fifo_flush | (hold & ~fifo_valid));

    // A multicast hit counts from its lookup result until it is abandoned here
    // or its last copy has been sent, so that no pause of the line can hide it
    // from MC_COUNT.
    assign count_cell = result_q & hit_q & entry_q[0] & cell_q & ~abandon;

    // cell close: last payload word written and the arrival register free
    assign write_done = ~pending_valid_q | cs_wr_ready;
    assign close_go = close_q & write_done & (~hit_q | ~arr_valid_q);

    // way port use
    assign clear_last = way_men_q[0] & (way_addr_q == 9'd511);
    assign tbl_issue = tbl_req & ~tbl_sel[2] & ~tbl_busy_q & ~clear_q & ~hold & ~header_go;
    assign addr_load = restart | clear_q | header_go | tbl_issue;

    // cell and pipeline state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cell_q <= 1'b0;
            drop_q <= 1'b0;
            close_q <= 1'b0;
            kept_q <= 1'b0;
            word_q <= 4'd0;
            pending_valid_q <= 1'b0;
            look_q <= 3'b000;
            arr_valid_q <= 1'b0;
            ev_miss_q <= 1'b0;
            ev_no_slot_q <= 1'b0;
            result_q <= 1'b0;
            counted_q <= 1'b0;
            mc_lookup_q <= 1'b0;
            mc_abandon_q <= 1'b0;
        end else if (restart) begin
            cell_q <= 1'b0;
            drop_q <= 1'b0;
            close_q <= 1'b0;
            kept_q <= 1'b0;
            word_q <= 4'd0;
            pending_valid_q <= 1'b0;
            look_q <= 3'b000;
            arr_valid_q <= 1'b0;
            ev_miss_q <= 1'b0;
            ev_no_slot_q <= 1'b0;
            result_q <= 1'b0;
            counted_q <= 1'b0;
            mc_lookup_q <= 1'b0;
            mc_abandon_q <= 1'b0;
        end else begin
            look_q <= {look_q[1:0], header_go};
            ev_no_slot_q <= header_drop;
            ev_miss_q <= close_go & ~hit_q;
            result_q <= look_q[2];
            mc_lookup_q <= count_cell;
            mc_abandon_q <= abandon & counted_q;

            if (count_cell)
                counted_q <= 1'b1;
            else if (abandon | last_pop)
                counted_q <= 1'b0;

            if (header_go)
                cell_q <= 1'b1;
            else if (last_pop | abandon)
                cell_q <= 1'b0;

            if (header_drop)
                drop_q <= ~fifo_end;
            else if ((pop & fifo_end) | fifo_flush | (hold & ~fifo_valid))
                drop_q <= 1'b0;

            if (last_pop)
                close_q <= 1'b1;
            else if (close_go)
                close_q <= 1'b0;

            if (header_go)
                kept_q <= 1'b0;
            else if (abandon | (close_go & ~hit_q))
                kept_q <= 1'b1;

            if (header_go)
                word_q <= 4'd1;
            else if (payload_pop)
                word_q <= word_q + 4'd1;

            if (even_pop)
                pending_valid_q <= 1'b1;
            else if (cs_wr_ready | abandon)
                pending_valid_q <= 1'b0;

            if (close_go & hit_q)
                arr_valid_q <= 1'b1;
            else if (arr_ready)
                arr_valid_q <= 1'b0;
        end
    end

    // clear and way port controls
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_q <= 1'b1;
            init_done_q <= 1'b0;
            way_men_q <= 4'b0000;
            way_wen_q <= 1'b0;
            way_ren_q <= 1'b0;
        end else if (restart) begin
            clear_q <= 1'b1;
            init_done_q <= 1'b0;
            way_men_q <= 4'b0000;
            way_wen_q <= 1'b0;
            way_ren_q <= 1'b0;
        end else if (clear_q) begin
            clear_q <= ~clear_last;
            init_done_q <= clear_last;
            way_men_q <= {4{~clear_last}};
            way_wen_q <= ~clear_last;
            way_ren_q <= 1'b0;
        end else if (header_go) begin
            way_men_q <= 4'b1111;
            way_wen_q <= 1'b0;
            way_ren_q <= 1'b1;
        end else if (tbl_issue) begin
            way_men_q <= 4'b0001 << tbl_sel[1:0];
            way_wen_q <= tbl_write;
            way_ren_q <= ~tbl_write;
        end else begin
            way_men_q <= 4'b0000;
            way_wen_q <= 1'b0;
            way_ren_q <= 1'b0;
        end
    end

    // way address
    wire        addr_clk;
    wire [27:0] header_key;
    wire [8:0]  header_set;

    assign header_key = fifo_data[31:4];
    assign header_set = header_key[8:0] ^ header_key[17:9] ^ header_key[26:18] ^ {8'b0, header_key[27]};

    ipp_clock_gate u_addr_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(addr_load),
        .test_enable(scan_en),
        .gated_clk(addr_clk)
    );

    // The address starts the clear at set 0, so it has a reset value.
    always @(posedge addr_clk or negedge rst_n) begin
        if (!rst_n)
            way_addr_q <= 9'd0;
        else if (restart)
            way_addr_q <= 9'd0;
        else if (clear_q)
            way_addr_q <= way_addr_q + {8'd0, way_men_q[0]};
        else if (header_go)
            way_addr_q <= header_set;
        else
            way_addr_q <= tbl_index;
    end

    // The clear writes zero, table writes take the held command data.
    assign way_wdata = tbl_wdata & {64{~clear_q}};

    // Table commands. The read data select is registered a stage early from the held
    // command, because tbl_write and tbl_sel come from the register file across the die
    // and tbl_rdata goes back there in the same cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tbl_busy_q <= 1'b0;
            tbl_stage_q <= 3'b000;
            tbl_read_way_q <= 4'b0000;
        end else begin
            tbl_busy_q <= tbl_issue | (tbl_busy_q & (tbl_req | (|tbl_stage_q)));
            tbl_stage_q <= {tbl_stage_q[1:0], tbl_issue};
            tbl_read_way_q <= {4{tbl_stage_q[1] & ~tbl_write}} & (4'b0001 << tbl_sel[1:0]);
        end
    end

    assign tbl_done = tbl_stage_q[2];
    assign tbl_rdata = ({64{tbl_read_way_q[0]}} & way0_rdata)
                     | ({64{tbl_read_way_q[1]}} & way1_rdata)
                     | ({64{tbl_read_way_q[2]}} & way2_rdata)
                     | ({64{tbl_read_way_q[3]}} & way3_rdata);

    // header registers
    wire header_clk;

    ipp_clock_gate u_header_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(header_go),
        .test_enable(scan_en),
        .gated_clk(header_clk)
    );

    always @(posedge header_clk) begin
        key_q <= header_key;
        ptclp_q <= fifo_data[3:0];
        gen_q <= mc_gen;
        slot_q <= kept_q ? slot_q : free_slot;
    end

    // payload pairs
    wire stage_clk;
    wire pending_clk;

    ipp_clock_gate u_stage_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(odd_pop),
        .test_enable(scan_en),
        .gated_clk(stage_clk)
    );

    always @(posedge stage_clk)
        stage_q <= fifo_data;

    ipp_clock_gate u_pending_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(even_pop),
        .test_enable(scan_en),
        .gated_clk(pending_clk)
    );

    always @(posedge pending_clk)
        pending_data_q <= {stage_q, fifo_data};

    // The word number sets the cell store's ready, so it must not be unknown after reset.
    always @(posedge pending_clk or negedge rst_n) begin
        if (!rst_n)
            pending_word_q <= 3'd1;
        else
            pending_word_q <= word_q[3:1];
    end

    assign cs_wr_valid = pending_valid_q;
    assign cs_wr_slot = slot_q;
    assign cs_wr_word = pending_word_q;
    assign cs_wr_data = pending_data_q;

    // way compare and select
    wire [3:0]  way_match;
    wire [3:0]  way_first;
    wire [34:0] match_entry;
    wire        result_clk;

    assign way_match[0] = way0_rdata[63] & (way0_rdata[62:35] == key_q);
    assign way_match[1] = way1_rdata[63] & (way1_rdata[62:35] == key_q);
    assign way_match[2] = way2_rdata[63] & (way2_rdata[62:35] == key_q);
    assign way_match[3] = way3_rdata[63] & (way3_rdata[62:35] == key_q);

    assign way_first[0] = way_match[0];
    assign way_first[1] = way_match[1] & ~way_match[0];
    assign way_first[2] = way_match[2] & ~(|way_match[1:0]);
    assign way_first[3] = way_match[3] & ~(|way_match[2:0]);

    assign match_entry = ({35{way_first[0]}} & way0_rdata[34:0])
                       | ({35{way_first[1]}} & way1_rdata[34:0])
                       | ({35{way_first[2]}} & way2_rdata[34:0])
                       | ({35{way_first[3]}} & way3_rdata[34:0]);

    ipp_clock_gate u_result_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(look_q[2]),
        .test_enable(scan_en),
        .gated_clk(result_clk)
    );

    always @(posedge result_clk) begin
        hit_q <= |way_match;
        entry_q <= match_entry;
    end

    // arrival register
    wire arrival_clk;

    ipp_clock_gate u_arrival_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(close_go & hit_q),
        .test_enable(scan_en),
        .gated_clk(arrival_clk)
    );

    always @(posedge arrival_clk) begin
        arr_slot_q <= slot_q;
        arr_entry_q <= entry_q;
        arr_ptclp_q <= ptclp_q;
        arr_gen_q <= gen_q;
    end

    assign arr_valid = arr_valid_q;
    assign arr_slot = arr_slot_q;
    assign arr_entry = arr_entry_q;
    assign arr_ptclp = arr_ptclp_q;
    assign arr_gen = arr_gen_q;

    // The generation is that of the cell in progress, which stays in gen_q
    // for a cycle after it is abandoned.
    assign mc_lookup = mc_lookup_q;
    assign mc_abandon = mc_abandon_q;
    assign mc_cell_gen = gen_q;

    // lookup ways
    ipp_sram_512x64 u_way0 (
        .clk(clk),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .men(way_men_q[0]),
        .wen(way_wen_q),
        .ren(way_ren_q),
        .addr(way_addr_q),
        .wdata(way_wdata),
        .wmask({64{1'b1}}),
        .rdata(way0_rdata),
        .bist_en(bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_compare(bist_compare),
        .bist_expect(bist_expect),
        .bist_error(bist_error[0])
    );

    ipp_sram_512x64 u_way1 (
        .clk(clk),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .men(way_men_q[1]),
        .wen(way_wen_q),
        .ren(way_ren_q),
        .addr(way_addr_q),
        .wdata(way_wdata),
        .wmask({64{1'b1}}),
        .rdata(way1_rdata),
        .bist_en(bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_compare(bist_compare),
        .bist_expect(bist_expect),
        .bist_error(bist_error[1])
    );

    ipp_sram_512x64 u_way2 (
        .clk(clk),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .men(way_men_q[2]),
        .wen(way_wen_q),
        .ren(way_ren_q),
        .addr(way_addr_q),
        .wdata(way_wdata),
        .wmask({64{1'b1}}),
        .rdata(way2_rdata),
        .bist_en(bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_compare(bist_compare),
        .bist_expect(bist_expect),
        .bist_error(bist_error[2])
    );

    ipp_sram_512x64 u_way3 (
        .clk(clk),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .men(way_men_q[3]),
        .wen(way_wen_q),
        .ren(way_ren_q),
        .addr(way_addr_q),
        .wdata(way_wdata),
        .wmask({64{1'b1}}),
        .rdata(way3_rdata),
        .bist_en(bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_compare(bist_compare),
        .bist_expect(bist_expect),
        .bist_error(bist_error[3])
    );

    assign init_done = init_done_q;
    assign idle = ~clear_q & ~cell_q & ~drop_q & ~close_q & ~pending_valid_q & ~arr_valid_q & ~(|look_q) & ~tbl_busy_q;
    assign ev_miss = ev_miss_q;
    assign ev_no_slot = ev_no_slot_q;

endmodule
