// Asynchronous cell FIFO from the line clock to the core clock. Entries are
// flip-flops written on the line side, and the core side moves them through a
// multiplexer into a two-word output stage, so the consumer sees registers only.
// The pointers cross in Gray code, and the write side counts a word as used
// until the consumer has popped it from the stage. Each side stops and clears
// its own pointer while the other side's reset flag is up.
module ipp_ingress_fifo (
    input  wire        wr_clk,
    input  wire        wr_rst_n,
    input  wire        rd_clk,
    input  wire        rd_rst_n,
    input  wire        scan_en,
    input  wire        wr_valid,
    input  wire [31:0] wr_data,
    input  wire        wr_start,
    input  wire        wr_end,
    input  wire [5:0]  wr_events,
    input  wire [2:0]  wr_status,
    output wire        rd_valid,
    output wire [31:0] rd_data,
    output wire        rd_start,
    output wire        rd_end,
    input  wire        rd_ready,
    output wire        rd_flush,
    output reg  [6:0]  rd_events,
    output wire [2:0]  rd_status
);

    // The pointers need two stages more than the reset flags, one for a flag
    // whose first stage misses an edge and one for the registered stop state.
    // With fewer, a pointer cleared by a reset can show a false word before
    // the stop state has risen.
    localparam POINTER_STAGES = 4;
    localparam EVENT_STAGES = 4;

    function [5:0] to_gray;
        input [5:0] value;
        begin
            to_gray = value ^ (value >> 1);
        end
    endfunction

    function [5:0] from_gray;
        input [5:0] gray;
        integer i;
        begin
            from_gray[5] = gray[5];
            for (i = 4; i >= 0; i = i - 1)
                from_gray[i] = from_gray[i + 1] ^ gray[i];
        end
    endfunction

    // reset flags
    reg  wr_resetting;
    reg  rd_resetting;
    reg  wr_stopped;
    reg  rd_stopped;
    wire core_in_reset;
    wire line_in_reset;

    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n)
            wr_resetting <= 1'b1;
        else
            wr_resetting <= 1'b0;
    end

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n)
            rd_resetting <= 1'b1;
        else
            rd_resetting <= 1'b0;
    end

    ipp_sync #(
        .STAGES(2),
        .RESET_VALUE(1'b1)
    ) u_core_reset_sync (
        .clk(wr_clk),
        .rst_n(wr_rst_n),
        .d(rd_resetting),
        .q(core_in_reset)
    );

    ipp_sync #(
        .STAGES(2),
        .RESET_VALUE(1'b1)
    ) u_line_reset_sync (
        .clk(rd_clk),
        .rst_n(rd_rst_n),
        .d(wr_resetting),
        .q(line_in_reset)
    );

    // write side
    reg  [5:0] wr_ptr;
    reg  [5:0] wr_gray;
    reg        in_cell;
    reg  [6:0] event_toggle;
    wire [5:0] rd_gray_wr;

    wire [5:0] used = wr_ptr - from_gray(rd_gray_wr);
    wire       room = used <= 6'd19;
    wire       cell_offer = wr_valid & wr_start & ~wr_stopped;
    wire       cell_drop = cell_offer & ~room;
    wire       wr_push = wr_valid & ~wr_stopped & (wr_start ? room : in_cell);
    wire [5:0] wr_ptr_next = wr_ptr + 6'd1;

    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_stopped <= 1'b1;
            wr_ptr <= 6'd0;
            wr_gray <= 6'd0;
            in_cell <= 1'b0;
            event_toggle <= 7'd0;
        end else begin
            wr_stopped <= core_in_reset;
            if (wr_stopped) begin
                wr_ptr <= 6'd0;
                wr_gray <= 6'd0;
                in_cell <= 1'b0;
                event_toggle <= 7'd0;
            end else begin
                if (wr_push) begin
                    wr_ptr <= wr_ptr_next;
                    wr_gray <= to_gray(wr_ptr_next);
                end
                if (wr_valid & wr_start)
                    in_cell <= room & ~wr_end;
                else if (wr_valid & wr_end)
                    in_cell <= 1'b0;
                event_toggle <= event_toggle ^ {cell_drop, wr_events};
            end
        end
    end

    // Entries, one clock gate each. The gates stay shut through a line reset. The
    // entries have no reset, and the core side can still be reading one until the
    // reset flag reaches it.
    wire [34*32-1:0] entries;

    genvar slot;
    generate
        for (slot = 0; slot < 32; slot = slot + 1) begin : g_entry
            wire       entry_clk;
            reg [33:0] entry_q;

            ipp_clock_gate u_gate (
                .clk(wr_clk),
                .rst_n(1'b1),
                .enable(wr_push & (wr_ptr[4:0] == slot)),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk)
                entry_q <= {wr_start, wr_end, wr_data};

            assign entries[34*slot +: 34] = entry_q;
        end
    endgenerate

    // pointer crossings
    wire [5:0] wr_gray_rd;
    reg  [5:0] rd_gray;

    genvar bit_n;
    generate
        for (bit_n = 0; bit_n < 6; bit_n = bit_n + 1) begin : g_pointer
            ipp_sync #(
                .STAGES(POINTER_STAGES),
                .RESET_VALUE(1'b0)
            ) u_wr_gray_sync (
                .clk(rd_clk),
                .rst_n(rd_rst_n),
                .d(wr_gray[bit_n]),
                .q(wr_gray_rd[bit_n])
            );

            ipp_sync #(
                .STAGES(POINTER_STAGES),
                .RESET_VALUE(1'b0)
            ) u_rd_gray_sync (
                .clk(wr_clk),
                .rst_n(wr_rst_n),
                .d(rd_gray[bit_n]),
                .q(rd_gray_wr[bit_n])
            );
        end
    endgenerate

    // Read side. The fetch pointer moves words from the entries into the
    // output stage and the release pointer follows the consumer's pops. Only
    // the release pointer crosses, so a word in the stage still counts as used.
    reg  [5:0]  rd_ptr;
    reg  [5:0]  fetch_ptr;
    reg  [5:0]  fetch_gray;
    reg         out_valid_q;
    reg         spare_valid_q;
    reg  [33:0] out_q;
    reg  [33:0] spare_q;

    wire [5:0]  rd_ptr_next = rd_ptr + 6'd1;
    wire [5:0]  fetch_ptr_next = fetch_ptr + 6'd1;
    wire [33:0] fetched = entries[34*fetch_ptr[4:0] +: 34];
    wire        rd_pop = out_valid_q & rd_ready;

    // A fetch depends on registers only. The stage stops fetching one cycle
    // early on the line reset flag, so rd_valid is already low when rd_flush rises.
    wire        fetch = ~line_in_reset & ~rd_stopped & ~spare_valid_q & (fetch_gray != wr_gray_rd);
    wire        out_load = (fetch & (~out_valid_q | rd_pop)) | (spare_valid_q & rd_pop);
    wire        spare_load = fetch & out_valid_q & ~rd_pop;

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_stopped <= 1'b1;
            rd_ptr <= 6'd0;
            rd_gray <= 6'd0;
            fetch_ptr <= 6'd0;
            fetch_gray <= 6'd0;
            out_valid_q <= 1'b0;
            spare_valid_q <= 1'b0;
        end else begin
            rd_stopped <= line_in_reset;
            if (rd_stopped) begin
                rd_ptr <= 6'd0;
                rd_gray <= 6'd0;
                fetch_ptr <= 6'd0;
                fetch_gray <= 6'd0;
            end else begin
                if (rd_pop) begin
                    rd_ptr <= rd_ptr_next;
                    rd_gray <= to_gray(rd_ptr_next);
                end
                if (fetch) begin
                    fetch_ptr <= fetch_ptr_next;
                    fetch_gray <= to_gray(fetch_ptr_next);
                end
            end
            if (line_in_reset | rd_stopped) begin
                out_valid_q <= 1'b0;
                spare_valid_q <= 1'b0;
            end else begin
                out_valid_q <= fetch | spare_valid_q | (out_valid_q & ~rd_pop);
                spare_valid_q <= spare_valid_q ? ~rd_pop : spare_load;
            end
        end
    end

    // output stage
    wire out_clk;
    wire spare_clk;

    ipp_clock_gate u_out_gate (
        .clk(rd_clk),
        .rst_n(rd_rst_n),
        .enable(out_load),
        .test_enable(scan_en),
        .gated_clk(out_clk)
    );

    always @(posedge out_clk)
        out_q <= spare_valid_q ? spare_q : fetched;

    ipp_clock_gate u_spare_gate (
        .clk(rd_clk),
        .rst_n(rd_rst_n),
        .enable(spare_load),
        .test_enable(scan_en),
        .gated_clk(spare_clk)
    );

    always @(posedge spare_clk)
        spare_q <= fetched;

    assign rd_valid = out_valid_q;
    assign rd_start = out_q[33];
    assign rd_end = out_q[32];
    assign rd_data = out_q[31:0];
    assign rd_flush = rd_stopped;

    // Event toggles are ignored while stopped, because the line reset clears
    // them after its flag has already stopped this side.
    wire [6:0] event_rd;
    reg  [6:0] event_seen;

    generate
        for (bit_n = 0; bit_n < 7; bit_n = bit_n + 1) begin : g_event
            ipp_sync #(
                .STAGES(EVENT_STAGES),
                .RESET_VALUE(1'b0)
            ) u_event_sync (
                .clk(rd_clk),
                .rst_n(rd_rst_n),
                .d(event_toggle[bit_n]),
                .q(event_rd[bit_n])
            );
        end
    endgenerate

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            event_seen <= 7'd0;
            rd_events <= 7'd0;
        end else begin
            event_seen <= event_rd;
            rd_events <= (event_rd ^ event_seen) & {7{~rd_stopped}};
        end
    end

    // Status levels. The state code takes a value only once two samples agree,
    // because its two bits can cross in different cycles.
    wire [2:0] status_rd;
    reg  [1:0] state_sample;
    reg  [1:0] state_stable;

    generate
        for (bit_n = 0; bit_n < 3; bit_n = bit_n + 1) begin : g_status
            ipp_sync #(
                .STAGES(2),
                .RESET_VALUE(1'b0)
            ) u_status_sync (
                .clk(rd_clk),
                .rst_n(rd_rst_n),
                .d(wr_status[bit_n]),
                .q(status_rd[bit_n])
            );
        end
    endgenerate

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            state_sample <= 2'd0;
            state_stable <= 2'd0;
        end else begin
            state_sample <= status_rd[2:1];
            if (status_rd[2:1] == state_sample)
                state_stable <= state_sample;
        end
    end

    assign rd_status = {state_stable, status_rd[0]};

endmodule
