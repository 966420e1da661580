// Lane receive and deskew. Each lane writes its bytes, with their marker flags,
// into its own 8-entry buffer. While unaligned a lane drops bytes from its head
// until the head is marked, and once all four heads are marked the lanes pop
// together, one word per cycle. A word with mixed marker flags or a buffer
// overflow is an alignment error, which empties all four buffers.
module ipp_lane_rx (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [31:0] lane_data,
    input  wire [3:0]  lane_valid,
    input  wire [3:0]  lane_mark,
    output reg         word_valid,
    output reg  [31:0] word_data,
    output reg         aligned,
    output reg         align_error
);

    // port registers
    reg  [31:0] data_q;
    reg  [3:0]  valid_q;
    reg  [3:0]  mark_q;

    always @(posedge clk)
        data_q <= lane_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 4'b0;
            mark_q <= 4'b0;
        end else begin
            valid_q <= lane_valid;
            mark_q <= lane_mark;
        end
    end

    // lane buffers
    wire [35:0] head;
    wire [3:0]  head_mark;
    wire [3:0]  nonempty;
    wire [3:0]  full;
    wire [3:0]  overflow;
    wire [3:0]  pop;

    wire all_ready = &nonempty;
    wire all_marked = &head_mark;
    wire none_marked = ~|head_mark;
    wire word_out = all_ready & (all_marked | (aligned & none_marked));
    wire mismatch = aligned & all_ready & ~all_marked & ~none_marked;
    wire restart = mismatch | (|overflow);

    // A restart empties a buffer by moving its read pointer up to the write
    // pointer. The byte arriving with a mismatch is kept, because it follows
    // the word in question, and a byte arriving with an overflow is dropped.
    wire keep_byte = mismatch | ~(|overflow);

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            reg  [3:0]  wr_ptr;
            reg  [3:0]  rd_ptr;
            wire [71:0] entries;
            wire        push = valid_q[lane];

            assign nonempty[lane] = wr_ptr != rd_ptr;
            assign full[lane] = (wr_ptr ^ rd_ptr) == 4'b1000;
            assign head[9*lane +: 9] = entries[9*rd_ptr[2:0] +: 9];
            assign head_mark[lane] = head[9*lane + 8];
            assign pop[lane] = word_out | (~aligned & nonempty[lane] & ~head_mark[lane]);
            assign overflow[lane] = push & full[lane] & ~pop[lane];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    wr_ptr <= 4'd0;
                    rd_ptr <= 4'd0;
                end else begin
                    if (push & keep_byte)
                        wr_ptr <= wr_ptr + 4'd1;
                    if (restart)
                        rd_ptr <= wr_ptr;
                    else if (pop[lane])
                        rd_ptr <= rd_ptr + 4'd1;
                end
            end

            genvar slot;
            for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
                wire      slot_clk;
                reg [8:0] slot_q;

                ipp_clock_gate u_gate (
                    .clk(clk),
                    .rst_n(rst_n),
                    .enable(push & (wr_ptr[2:0] == slot)),
                    .test_enable(scan_en),
                    .gated_clk(slot_clk)
                );

                always @(posedge slot_clk)
                    slot_q <= {mark_q[lane], data_q[8*lane +: 8]};

                assign entries[9*slot +: 9] = slot_q;
            end
        end
    endgenerate

    // alignment state and error
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned <= 1'b0;
            align_error <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            align_error <= restart;
            word_valid <= word_out;
            if (restart)
                aligned <= 1'b0;
            else if (word_out)
                aligned <= 1'b1;
        end
    end

    // output word, lane 0 first
    wire word_clk;

    ipp_clock_gate u_word_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(word_out),
        .test_enable(scan_en),
        .gated_clk(word_clk)
    );

    always @(posedge word_clk)
        word_data <= {head[7:0], head[16:9], head[25:18], head[34:27]};

endmodule
