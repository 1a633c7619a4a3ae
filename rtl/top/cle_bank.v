// Sample bank: request register, 512x32 SRAM and output capture register.
module cle_bank (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        req_valid,
    input  wire        req_write,
    input  wire [8:0]  req_addr,
    input  wire [31:0] req_wdata,
    output wire [31:0] rsp_rdata
);

    // REQUEST REGISTER
    reg        request_valid;
    reg        request_write;
    reg [8:0]  request_addr;
    reg [31:0] request_wdata;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            request_write <= 1'b0;
        end else begin
            request_valid <= req_valid;
            request_write <= req_write;
        end
    end

    always @(posedge clk) begin
        request_addr <= req_addr;
        request_wdata <= req_wdata;
    end

    // SRAM
    wire [31:0] sram_dout;

    RM_IHPSG13_1P_512x32_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (request_valid),
        .A_WEN       (request_write),
        .A_REN       (~request_write),
        .A_ADDR      (request_addr),
        .A_DIN       (request_wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (sram_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

    // OUTPUT CAPTURE
    // The capture register loads every cycle: the 6.4 ns access leaves no
    // room for an enable multiplexer, and the bank has no test enable for a
    // clock gate. The macro holds DOUT between reads, so the data bits only
    // toggle after a read.
    reg [31:0] capture_data;

    always @(posedge clk) begin
        capture_data <= sram_dout;
    end

    assign rsp_rdata = capture_data;

endmodule
