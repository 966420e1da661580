// Cell store: four 512x64 banks, word w of slot s in bank w mod 4 at {s, w[2]}
module ipp_cell_store (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,

    // payload writes
    input  wire        in_valid,
    input  wire [7:0]  in_slot,
    input  wire [2:0]  in_word,
    input  wire [63:0] in_data,
    output wire        in_ready,

    // word-0 writes
    input  wire        hd_valid,
    input  wire [7:0]  hd_slot,
    input  wire [63:0] hd_data,
    input  wire [63:0] hd_mask,
    output wire        hd_ready,

    // transmit reads
    input  wire        rd_valid,
    input  wire [7:0]  rd_slot,
    input  wire [2:0]  rd_word,
    output wire [63:0] rd_data,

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

    // bank decode
    wire [3:0]  read_bank;
    wire [3:0]  payload_bank;
    wire [3:0]  payload_want;
    wire [3:0]  bank_men;
    wire [3:0]  bank_wen;
    wire [8:0]  read_addr;
    wire [8:0]  payload_addr;
    wire [8:0]  bank0_addr;
    wire [8:0]  bank1_addr;
    wire [8:0]  bank2_addr;
    wire [8:0]  bank3_addr;
    wire [63:0] bank0_wdata;
    wire [63:0] bank0_wmask;
    wire [63:0] bank0_rdata;
    wire [63:0] bank1_rdata;
    wire [63:0] bank2_rdata;
    wire [63:0] bank3_rdata;

    assign read_bank = {4{rd_valid}} & (4'b0001 << rd_word[1:0]);
    assign payload_bank = 4'b0001 << in_word[1:0];
    assign payload_want = {4{in_valid}} & payload_bank;

    // Arbitration: read, then header, then payload. The enables and selects
    // are written out per bank, without the ready signals, so that each macro
    // input is a short function of the input registers of the three ports.
    assign hd_ready = ~read_bank[0];
    assign in_ready = ~|(payload_bank & (read_bank | {3'b000, hd_valid}));

    assign bank_men = read_bank | payload_want | {3'b000, hd_valid};
    assign bank_wen = ~read_bank & (payload_want | {3'b000, hd_valid});

    // addresses
    assign read_addr = {rd_slot, rd_word[2]};
    assign payload_addr = {in_slot, in_word[2]};
    assign bank0_addr = read_bank[0] ? read_addr : (hd_valid ? {hd_slot, 1'b0} : payload_addr);
    assign bank1_addr = read_bank[1] ? read_addr : payload_addr;
    assign bank2_addr = read_bank[2] ? read_addr : payload_addr;
    assign bank3_addr = read_bank[3] ? read_addr : payload_addr;

    // word 0 takes the header data and mask
    assign bank0_wdata = hd_valid ? hd_data : in_data;
    assign bank0_wmask = hd_valid ? hd_mask : {64{1'b1}};

    ipp_sram_512x64 u_bank0 (
        .clk(clk),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .men(bank_men[0]),
        .wen(bank_wen[0]),
        .ren(read_bank[0]),
        .addr(bank0_addr),
        .wdata(bank0_wdata),
        .wmask(bank0_wmask),
        .rdata(bank0_rdata),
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

    ipp_sram_512x64 u_bank1 (
        .clk(clk),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .men(bank_men[1]),
        .wen(bank_wen[1]),
        .ren(read_bank[1]),
        .addr(bank1_addr),
        .wdata(in_data),
        .wmask({64{1'b1}}),
        .rdata(bank1_rdata),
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

    ipp_sram_512x64 u_bank2 (
        .clk(clk),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .men(bank_men[2]),
        .wen(bank_wen[2]),
        .ren(read_bank[2]),
        .addr(bank2_addr),
        .wdata(in_data),
        .wmask({64{1'b1}}),
        .rdata(bank2_rdata),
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

    ipp_sram_512x64 u_bank3 (
        .clk(clk),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .men(bank_men[3]),
        .wen(bank_wen[3]),
        .ren(read_bank[3]),
        .addr(bank3_addr),
        .wdata(in_data),
        .wmask({64{1'b1}}),
        .rdata(bank3_rdata),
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

    // read data select, two cycles behind the read
    reg [3:0] read_bank_d1;
    reg [3:0] read_bank_d2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_bank_d1 <= 4'b0000;
            read_bank_d2 <= 4'b0000;
        end else begin
            read_bank_d1 <= read_bank;
            read_bank_d2 <= read_bank_d1;
        end
    end

    assign rd_data = ({64{read_bank_d2[0]}} & bank0_rdata)
                   | ({64{read_bank_d2[1]}} & bank1_rdata)
                   | ({64{read_bank_d2[2]}} & bank2_rdata)
                   | ({64{read_bank_d2[3]}} & bank3_rdata);

endmodule
