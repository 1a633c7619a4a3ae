// Bank crossbar: slice input registers, per-bank arbiter, return select and repeaters.
module cle_xbar (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [3:0]   sreq_valid,
    input  wire [3:0]   sreq_write,
    input  wire [11:0]  sreq_bank,
    input  wire [35:0]  sreq_addr,
    input  wire [127:0] sreq_wdata,
    output reg  [3:0]   srsp_valid,
    output reg  [127:0] srsp_rdata,
    input  wire         wreq_valid,
    input  wire [2:0]   wreq_bank,
    input  wire [8:0]   wreq_addr,
    input  wire [31:0]  wreq_wdata,
    output wire         wreq_grant,
    output wire [7:0]   breq_valid,
    output wire [7:0]   breq_write,
    output wire [71:0]  breq_addr,
    output wire [255:0] breq_wdata,
    input  wire [255:0] brsp_rdata,
    output wire         conflict
);

    // INPUT REGISTERS (EDGE 1)
    reg [3:0]   in_valid;
    reg [3:0]   in_write;
    reg [11:0]  in_bank;
    reg [35:0]  in_addr;
    reg [127:0] in_wdata;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 4'b0000;
            in_write <= 4'b0000;
        end else begin
            in_valid <= sreq_valid;
            in_write <= sreq_write;
        end
    end

    always @(posedge clk) begin
        in_bank <= sreq_bank;
        in_addr <= sreq_addr;
        in_wdata <= sreq_wdata;
    end

    // ARBITRATION AND BANK SELECT
    wire [31:0] slice_win;  // bit 4b+s: slice s granted bank b
    wire [7:0]  writer_win;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            wire [3:0] hit;
            wire [3:0] win;

            assign hit[0] = in_valid[0] & (in_bank[2:0] == bank);
            assign hit[1] = in_valid[1] & (in_bank[5:3] == bank);
            assign hit[2] = in_valid[2] & (in_bank[8:6] == bank);
            assign hit[3] = in_valid[3] & (in_bank[11:9] == bank);

            assign win[0] = hit[0];
            assign win[1] = hit[1] & ~hit[0];
            assign win[2] = hit[2] & ~(|hit[1:0]);
            assign win[3] = hit[3] & ~(|hit[2:0]);
            assign slice_win[4*bank +: 4] = win;

            assign writer_win[bank] = wreq_valid & (wreq_bank == bank) & ~(|hit);

            assign breq_valid[bank] = (|hit) | writer_win[bank];
            assign breq_write[bank] = (|(win & in_write)) | writer_win[bank];

            assign breq_addr[9*bank +: 9] = ({9{win[0]}} & in_addr[8:0])
                                          | ({9{win[1]}} & in_addr[17:9])
                                          | ({9{win[2]}} & in_addr[26:18])
                                          | ({9{win[3]}} & in_addr[35:27])
                                          | ({9{writer_win[bank]}} & wreq_addr);

            assign breq_wdata[32*bank +: 32] = ({32{win[0]}} & in_wdata[31:0])
                                             | ({32{win[1]}} & in_wdata[63:32])
                                             | ({32{win[2]}} & in_wdata[95:64])
                                             | ({32{win[3]}} & in_wdata[127:96])
                                             | ({32{writer_win[bank]}} & wreq_wdata);
        end
    endgenerate

    assign wreq_grant = |writer_win;

    // CONFLICT
    wire [3:0] slice_granted;

    genvar slice;
    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : g_granted
            assign slice_granted[slice] = |(slice_win & (32'h11111111 << slice));
        end
    endgenerate

    assign conflict = |(in_valid & ~slice_granted);

    always @(posedge clk) begin
        assert (!conflict);
    end

    // RETURN TAGS (EDGES 2 TO 4)
    // A refused read still returns a word, so that the slice's load queue
    // stays in step after the error.
    reg [3:0]  read_edge2;
    reg [3:0]  read_edge3;
    reg [3:0]  read_edge4;
    reg [11:0] bank_edge2;
    reg [11:0] bank_edge3;
    reg [11:0] bank_edge4;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_edge2 <= 4'b0000;
            read_edge3 <= 4'b0000;
            read_edge4 <= 4'b0000;
        end else begin
            read_edge2 <= in_valid & ~in_write;
            read_edge3 <= read_edge2;
            read_edge4 <= read_edge3;
        end
    end

    always @(posedge clk) begin
        bank_edge2 <= in_bank;
        bank_edge3 <= bank_edge2;
        bank_edge4 <= bank_edge3;
    end

    // RETURN SELECT (EDGE 5)
    reg [3:0]   select_valid;
    reg [127:0] select_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_valid <= 4'b0000;
        end else begin
            select_valid <= read_edge4;
        end
    end

    always @(posedge clk) begin
        select_data[31:0] <= brsp_rdata[32*bank_edge4[2:0] +: 32];
        select_data[63:32] <= brsp_rdata[32*bank_edge4[5:3] +: 32];
        select_data[95:64] <= brsp_rdata[32*bank_edge4[8:6] +: 32];
        select_data[127:96] <= brsp_rdata[32*bank_edge4[11:9] +: 32];
    end

    // RETURN REPEATERS (EDGE 6)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            srsp_valid <= 4'b0000;
        end else begin
            srsp_valid <= select_valid;
        end
    end

    always @(posedge clk) begin
        srsp_rdata <= select_data;
    end

endmodule
